# Partition constraints with an exception on a port that does not exist
source constraints/dstt_port.sdc
set_false_path -from [get_ports ing_nothing]
