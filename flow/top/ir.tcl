# Static IR drop of the top's grid on a stage's database

source flow/common.tcl
source flow/top/common.tcl
source flow/top/report.tcl

read_libraries {SS}
read_db $results/$::env(IR_STAGE).odb
read_top_constraints

report_top_ir ss $supply_voltage
