# The global route's hook set hold exceptions on the AXI ports for its repair
if {[info exists ::tcc_axi_ports]} {
  unset_path_exceptions -hold -from $::tcc_axi_ports
  unset_path_exceptions -hold -to $::tcc_axi_ports
}

# STAGE SUMMARY
# Worst of both corners: setup binds at the slow one and hold at the fast one
puts "Stage summary:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
