Ashburton-MIMO interface
========================

This document gives everything that is seen at the ports and registers of
``ashburton_mimo``. The function behind them is given in the specification
(Ashburton-MIMO specification).

Ports
-----

Every input and output is registered at the pin. Every port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in the SDC. Budgets count from the
mean clock arrival at the registers. Minimum delays are 0 ps on every port.

=====================  =====  ======  ==========  ==========================  ===============================
Port                   Dir    Width   Clock       Edge                        Budget (func)
=====================  =====  ======  ==========  ==========================  ===============================
``core_clk``           in     1                   west
``core_rst_n``         in     1       async       west                        asynchronous, active low
``mgmt_clk``           in     1                   west
``mgmt_rst_n``         in     1       async       west                        asynchronous, active low
``sample_data``        in     48      core_clk    west, middle                input 320 ps (ECO 420 ps)
``sample_valid``       in     1       core_clk    west, middle                input 320 ps (ECO 420 ps)
``sample_frame``       in     1       core_clk    west, middle                input 320 ps (ECO 420 ps)
``soft_data``          out    48      core_clk    east, middle                output 440 ps (ECO 485 ps)
``soft_valid``         out    1       core_clk    east, middle                output 440 ps (ECO 485 ps)
``soft_frame``         out    1       core_clk    east, middle                output 440 ps (ECO 485 ps)
``fec_bus_in``         in     256     core_clk    north, 37 um band on M5     input 400 ps
``fec_bus_out``        out    256     core_clk    south, 37 um band on M5     output 400 ps
``mgmt_in_data``       in     8       mgmt_clk    west                        input 1.3 ns
``mgmt_in_valid``      in     1       mgmt_clk    west                        input 1.3 ns
``mgmt_in_last``       in     1       mgmt_clk    west                        input 1.3 ns
``mgmt_out_data``      out    8       mgmt_clk    east                        output 1.3 ns
``mgmt_out_valid``     out    1       mgmt_clk    east                        output 1.3 ns
``mgmt_out_last``      out    1       mgmt_clk    east                        output 1.3 ns
``test_mode``          in     1       static      west                        30% of the period
``scan_en``            in     1       both        west                        30% of the period
``scan_in``            in     32      both        west                        30% of the period
``scan_out``           out    32      both        east                        30% of the period
=====================  =====  ======  ==========  ==========================  ===============================

Samples and soft decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~

``sample_data`` and ``soft_data`` share one layout. In each 12-bit field I is
in the low six bits and Q in the high six, both two's complement.

=======  ========================
Bits     Field
=======  ========================
[11:0]   earlier symbol of X
[23:12]  earlier symbol of Y
[35:24]  later symbol of X
[47:36]  later symbol of Y
=======  ========================

A pair is taken in every cycle in which ``sample_valid`` is high.
``sample_frame`` is taken with it and only in such a cycle. The soft decisions
of a pair leave 20 cycles after it entered: a pair on the sample ports in
cycle ``c`` is on the soft ports in cycle ``c + 20``, with ``soft_valid`` high
and ``soft_frame`` equal to its ``sample_frame``. In every other cycle
``soft_valid``, ``soft_frame`` and ``soft_data`` are 0. The tile keeps two
symbols a cycle for as long as ``sample_valid`` stays high.

Through-bus
~~~~~~~~~~~

``fec_bus_out`` gives the value of ``fec_bus_in`` two cycles later, in every
cycle, through both resets. The bus registers have no reset.

Management packets
------------------

The management chain carries byte packets from tile to tile at 312.5 MHz. A
packet is exactly eight bytes on consecutive cycles with ``mgmt_in_valid``
high, and ``mgmt_in_last`` high with the eighth byte only.

=====  ===========================================
Byte   Content
=====  ===========================================
0      hop count
1      opcode
2      address [15:8]
3      address [7:0]
4      data [31:24]
5      data [23:16]
6      data [15:8]
7      data [7:0]
=====  ===========================================

=============  ==========================================================
Opcode bits    Meaning
=============  ==========================================================
[6:0] = 0x01   read
[6:0] = 0x02   write
[7]            done, set by the tile that executed the packet
=============  ==========================================================

The tile stores a whole packet before it forwards it. Every packet is
forwarded with its hop count decremented (modulo 256). A packet with a hop
count of zero and the done bit clear is executed by this tile before it is
forwarded. A read replaces the four data bytes with the register's value and
sets the done bit. A write updates the register and sets the done bit. A
packet with another opcode, a read of an unmapped address, a write of an
unmapped or read-only address, and a command that is refused (see
Registers) is forwarded without the done bit and has no effect.

The forwarding latency is fixed: byte ``i`` of a packet that is on
``mgmt_in_*`` in cycle ``c + i`` is on ``mgmt_out_*`` in cycle ``c + i + 10``.
A packet whose byte 0 enters in cycle ``c`` is executed in cycle ``c + 9``,
the cycle before that byte leaves: a read takes the register's value, and a
write takes effect, at the end of that cycle. A packet may start in the cycle
after the last byte of the previous one. In every cycle without an outgoing
byte, ``mgmt_out_valid``, ``mgmt_out_last`` and ``mgmt_out_data`` are 0.

Any other sequence is discarded, neither executed nor forwarded. A sequence
ends with a byte that has ``mgmt_in_last`` high or with a cycle in which
``mgmt_in_valid`` is low, and the next valid byte starts a new packet. A
sequence of seven or nine bytes, a gap inside a packet and a packet cut by a
management reset are therefore discarded whole. Reads never depend on the
core clock, so the forwarding latency does not either. A tile never creates
a packet.

Registers
---------

Addresses are byte addresses of 32-bit registers. Unused bits read as 0 and
are ignored on a write.

=======  ================  ======  ============  =====================================================
Address  Name              Access  Reset         Fields
=======  ================  ======  ============  =====================================================
0x0000   ``ID``            RO      0x415301TT    [31:16] 0x4153, [15:8] version 1, [7:0] ``TAPS``
0x0004   ``CONTROL``       RW      0x00000008    [0] force_dd, [1] freeze, [4:2] mu, [5] frame_trigger
0x0008   ``SWITCH_COUNT``  RW      0x00002000    [15:0] valid pairs in CMA before DD
0x000C   ``WEIGHTS``       RW      0x00045678    [3:0] g0, [7:4] g1, [11:8] g2, [15:12] g3, [19:16] g4
0x0010   ``CMA_RADIUS``    RW      0x00000200    [15:0] radius R, unsigned
0x0014   ``DD_AMPLITUDE``  RW      0x00000010    [5:0] amplitude D, unsigned
0x0018   ``CAPTURE``       WO      0x00000000    [0] arm (write 1)
0x001C   ``TAP_COMMAND``   RW      0x00000000    [1:0] operation (1 store, 2 restore), [7:2] slot
0x0020   ``MEM_REQUEST``   RW      0x00000000    [15:8] word, [18:16] lane, [22:20] memory
0x0024   ``MEM_DATA``      RO      0x00000000    [31:0] data of the last completed read
0x0028   ``STATUS``        RO      0x00000000    see below
=======  ================  ======  ============  =====================================================

``TT`` in the ID is the value of ``TAPS``. ``CAPTURE`` reads as 0.

Configuration
~~~~~~~~~~~~~

``CONTROL`` to ``DD_AMPLITUDE`` form the configuration. After a write to any
of them, and when either reset ends, the management domain sends the whole
configuration to the core, which takes all of it in one cycle. A write during
a transfer is sent by the next transfer. The core takes a new configuration
within 24 management cycles of the write. ``mu`` is the step shift of the
accumulators, and ``frame_trigger`` makes a capture start at a frame marker.

Commands
~~~~~~~~

``CAPTURE``, ``TAP_COMMAND`` and ``MEM_REQUEST`` start an action in the core.
A write to one of them while its previous action is still busy is refused. A
write that starts an action is also refused while the management domain sees
the core in its reset (see Resets).

============  ==========================================================================
Register      Action
============  ==========================================================================
CAPTURE       Arms a capture. With ``frame_trigger`` clear the first valid pair that
              reaches the FIR output after the arm arrives is the trigger pair. With it
              set, the first such pair with its frame marker set is. An arm while a
              capture is armed or running is refused. A write with bit 0 clear is
              accepted and has no effect.
TAP_COMMAND   Operation 1 stores the accumulators in the slot. Operation 2 restores
              the slot into the accumulators. Other operations are refused.
MEM_REQUEST   Reads one 32-bit lane of a word into ``MEM_DATA``. Memory 0 to 3 are
              ``u_cap_pre_x``, ``u_cap_pre_y``, ``u_cap_post_x`` and ``u_cap_post_y``
              (lane 0), 4 is ``u_trace`` (lanes 0 and 1, lane 0 for bits [31:0]) and
              5 is ``u_tap_store`` (lanes 0 to 7, lane 0 for bits [31:0]). The tap
              store takes the word modulo 64. A read of a capture memory or the trace
              memory while a capture is armed or running is accepted and then refused
              by the core: ``read_refused`` is set and ``MEM_DATA`` is unchanged.
              Other memory or lane numbers are refused at the packet (no done bit).
============  ==========================================================================

A command reaches the core within 2 management cycles of the cycle that
executes its packet, and its busy bit falls within 8, or within 16 when a core
reset meets the command.

Status
~~~~~~

=======  =====================  ================================================================
Bits     Field                  Meaning
=======  =====================  ================================================================
[0]      ``dd_mode``            the core selects the DD error
[1]      ``capture_busy``       a capture is armed or running
[2]      ``capture_done``       a capture has completed since the last arm
[3]      ``read_busy``          a memory read is under way
[4]      ``read_refused``       the last memory read was refused by the core
[5]      ``command_busy``       a tap command is under way
[31:16]  ``pairs_seen``         valid pairs counted for the mode switch, saturating
=======  =====================  ================================================================

Bits 0, 1, 2 and 31 to 16 are mirrors of core state, loaded continually by a
handshake. A mirror is at most 16 management cycles old. Bits 3 to 5 belong to
the management domain: ``read_busy`` and ``command_busy`` rise with an accepted
write of ``MEM_REQUEST`` or ``TAP_COMMAND`` and fall when the core has finished.

Resets
------

========================  =================================================================================
Reset                     Effect
========================  =================================================================================
core reset alone          ``sample_valid`` is ignored and ``soft_valid`` is low. Every valid bit in the
                          pipeline is cleared, the accumulators return to their reset taps, the unwrap
                          phase and the pair counter are cleared, a capture stops and ``capture_done`` is
                          cleared. The core's copy of the configuration returns to its defaults. The
                          management domain sees a reset of at least one management cycle from at most 3
                          management cycles after it reaches the core until at most 3 after it ends, and
                          refuses an arm, a tap command or a memory request written while it sees the
                          reset. A shorter reset can pass unseen. A request that was accepted and reaches
                          the core during its reset, or in the 32 core cycles after it ends, is finished
                          without effect (a read is refused, an arm or tap command is dropped), so it is
                          never half executed. A request written in those 32 cycles waits for them and is
                          then executed. From 16 management cycles after the reset reaches the core,
                          ``capture_busy`` is clear until the next arm is written. The configuration
                          reaches the core again within 32 core cycles plus 4 management cycles of the
                          reset's end. Packets keep flowing.
management reset alone    ``mgmt_in_valid`` is ignored and ``mgmt_out_valid`` is low. A packet being
                          received or sent is dropped. The registers return to their reset values.
                          A configuration transfer in flight is completed with the values it started
                          with, and when the reset ends the defaults are sent to the core. The core runs
                          on the configuration that it last received until then. An action that the core
                          has already taken (capture, tap command, read) is completed in the core. The
                          result of a read is not written to ``MEM_DATA``.
both                      Both of the above. The registers and the core's copy of the configuration both
                          return to their defaults, whichever reset ends first, and a transfer that was
                          in flight is dropped or completed with its starting values. When both resets
                          have ended and the 32 core cycles after the core reset have passed, the
                          defaults are sent to the core.
========================  =================================================================================

The management domain learns of a core reset from a level that the core holds
for 32 core cycles after its reset ends, so even the shortest legal core reset
(three core cycles, shorter than one management cycle) is seen there at every
clock phase. No configuration transfer starts while that level is seen, and a
transfer that it cuts off is sent again.

Neither reset stops the through-bus. A reset pulse must last at least three
cycles of its clock with the clock running. The reset ends at the second rising
edge after the pin rises, and the ports of that domain accept a transfer from
the cycle that begins at that edge.

Conflicts
---------

=================================================  ==============================================================
Requests that meet                                 Outcome
=================================================  ==============================================================
gradient update and restore in one cycle           The restore loads the accumulators and that cycle's gradient
                                                   is lost.
gradient update and store in one cycle             The store writes the values held before the cycle, and the
                                                   update is applied.
restore, store and tap-store read                  One access a cycle, in the order restore, store, read. A
                                                   request that loses waits and is served in a later cycle.
restore and core reset                             The reset wins, and the restore is dropped. A restore that
                                                   reaches the core in the 32 cycles after the reset is dropped
                                                   too.
capture or trace write and readback                A readback while a capture is armed or running is refused,
                                                   so the two never meet.
configuration transfer and core reset              A transfer that arrives during the reset, or in the 32 core
                                                   cycles after it, is dropped, and the configuration is sent
                                                   again when the reset ends.
configuration transfer and management reset        The transfer in flight is completed with its starting values,
                                                   and the defaults follow when the reset ends.
register write and configuration transfer          The write is sent by the next transfer.
two packets                                        Never meet. The chain carries one packet at a time per tile.
=================================================  ==============================================================
