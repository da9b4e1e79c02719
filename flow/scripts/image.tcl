read_db $::env(BUILD)/$::env(STAGE).odb
save_image -width 800 $::env(BUILD)/reports/$::env(STAGE).png
