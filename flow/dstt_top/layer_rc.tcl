# Top level wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the power-only layers the extraction rules' resistance
# The platform leaves M8 and M9 at zero, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate wires from the extraction rules where the router's hook is given
# The values above fit wires at their layer's spacing. The tree's trunks carry
# the tree builder's rule of double spacing, which extraction prices at about
# 0.13 fF/um on M6 against 0.176 here, so with the trunks on M6 the estimate
# still put the clock 11 to 16% late at SS. This must follow every layer value.
if {[info exists ::env(ESTIMATE_RULES_TCL)] && $::env(ESTIMATE_RULES_TCL) ne ""} {
  source $::env(ESTIMATE_RULES_TCL)
}
