source flow/scripts/load.tcl
read_db $::env(FINAL_INPUT)
global_connect

# database and DEF before any extraction, which drops the router's patches
file mkdir $build/final
write_db $build/final/silverbell_eq.odb
write_def $build/final/silverbell_eq.def
write_verilog $build/final/silverbell_eq.v
