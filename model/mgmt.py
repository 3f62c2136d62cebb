"""Model of the management packet handler and its registers."""

from collections import deque

from core import DEFAULT_REGISTERS

LATENCY = 10
PACKET_BYTES = 8

ADDRESS = {
    "id": 0x00,
    "control": 0x04,
    "switch_count": 0x08,
    "weights": 0x0C,
    "cma_radius": 0x10,
    "dd_amplitude": 0x14,
    "capture": 0x18,
    "tap_command": 0x1C,
    "mem_request": 0x20,
    "mem_data": 0x24,
    "status": 0x28,
}

RESET = dict(DEFAULT_REGISTERS, tap_command=0, mem_request=0, mem_data=0)

MASK = {
    "control": 0x0000003F,
    "switch_count": 0x0000FFFF,
    "weights": 0x000FFFFF,
    "cma_radius": 0x0000FFFF,
    "dd_amplitude": 0x0000003F,
    "tap_command": 0x000000FF,
    "mem_request": 0x0077FF00,
}

MEMORY_LANES = {0: 1, 1: 1, 2: 1, 3: 1, 4: 2, 5: 8}

READ = 0x01
WRITE = 0x02
DONE = 0x80


def packet(hop, opcode, address, data=0):
    return [hop & 255, opcode & 255, (address >> 8) & 255, address & 255,
            (data >> 24) & 255, (data >> 16) & 255, (data >> 8) & 255, data & 255]


class Mgmt:
    """Bytes in, bytes out. Core actions are handed to an optional core object."""

    def __init__(self, taps=3, core=None):
        self.taps = taps
        self.core = core
        self.read_busy = 0
        self.command_busy = 0
        self.read_refused = 0
        self.reset()

    def reset(self):
        self.registers = dict(RESET)
        self.sequence = []
        self.outgoing = deque()
        self.cycle = 0

    def step(self, valid, last, data):
        """Takes the inputs of one cycle and gives the outputs of that cycle."""
        cycle = self.cycle
        self.cycle += 1
        if valid:
            self.sequence.append(data & 255)
            if last:
                if len(self.sequence) == PACKET_BYTES:
                    start = cycle - PACKET_BYTES + 1
                    forwarded = self.execute(self.sequence)
                    for index, value in enumerate(forwarded):
                        self.outgoing.append((start + LATENCY + index, index == PACKET_BYTES - 1, value))
                self.sequence = []
        else:
            self.sequence = []

        if self.outgoing and self.outgoing[0][0] == cycle:
            _, last_out, value = self.outgoing.popleft()
            return 1, int(last_out), value
        return 0, 0, 0

    def execute(self, received):
        forwarded = list(received)
        forwarded[0] = (received[0] - 1) & 255
        hop, opcode = received[0], received[1]
        if hop != 0 or opcode & DONE:
            return forwarded
        address = (received[2] << 8) | received[3]
        data = int.from_bytes(bytes(received[4:8]), "big")
        if opcode == READ:
            value = self.read(address)
            if value is None:
                return forwarded
            forwarded[4:8] = list(value.to_bytes(4, "big"))
        elif opcode == WRITE:
            if not self.write(address, data):
                return forwarded
        else:
            return forwarded
        forwarded[1] = opcode | DONE
        return forwarded

    def name(self, address):
        for name, value in ADDRESS.items():
            if value == address:
                return name
        return None

    def read(self, address):
        name = self.name(address)
        if name is None:
            return None
        if name == "id":
            return 0x41530100 | self.taps
        if name == "capture":
            return 0
        if name == "status":
            mirror = self.core.status() if self.core else 0
            return ((mirror & 0xFFFF0007) | (self.read_busy << 3) | (self.read_refused << 4)
                    | (self.command_busy << 5))
        return self.registers[name]

    def write(self, address, data):
        name = self.name(address)
        if name in (None, "id", "mem_data", "status"):
            return False
        if name == "capture":
            if not data & 1:
                return True
            if self.core and self.core.status() & 2:
                return False
            if self.core:
                self.core.arm()
            return True
        if name == "tap_command":
            if data & 3 not in (1, 2) or self.command_busy:
                return False
        if name == "mem_request":
            memory = (data >> 20) & 7
            lane = (data >> 16) & 7
            if lane >= MEMORY_LANES.get(memory, 0) or self.read_busy:
                return False
        self.registers[name] = data & MASK[name]
        return True
