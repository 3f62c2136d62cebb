# the ECO revision keeps every constraint of the base and takes the revised top-level budgets of the samples
# and soft decisions; shift mode keeps the base budgets
source [file join [file dirname [info script]] .. constraints flow.sdc]

# revised budgets
if {!$shift} {
  set_input_delay {*}$core_arrival -max 420 $sample_ports
  set_output_delay {*}$core_arrival -max 485 $soft_ports
}
