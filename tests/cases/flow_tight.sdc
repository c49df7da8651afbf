# Partition constraints with 300 ps of setup uncertainty
source constraints/dstt_port.sdc
set_clock_uncertainty -setup 300 [all_clocks]
