# STAGE SUMMARY
# Worst of both corners: setup binds at the slow one and hold at the fast one
puts "Stage summary:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
