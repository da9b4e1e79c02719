# the macro diode check on a stage's database, for example make check-diodes STAGE=5_8_closing_eco
source flow/scripts/load.tcl
source flow/scripts/ties.tcl
source flow/scripts/macro_diodes.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
check_macro_diodes $build/reports/${stage}_macro_diodes.rpt
