set platform $::env(PLATFORM_DIR)
set out $::env(TRIAL_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(ABSTRACT)
read_lef $out/thermal_sensor.lef
read_def $out/chip.def

# north-east corner of the block with the sensor and the die's margin above it
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set right [expr {double([$die xMax]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]
save_image -area [list [expr {$right - 60}] [expr {$top - 56}] $right $top] -width 900 $out/north_east.png
