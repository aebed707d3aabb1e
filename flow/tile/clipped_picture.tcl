# Picture of the ECO tile's south edge, with the clipped flag's cells and nets highlighted.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set handle [open $::env(PICTURE_CELLS)]
set cells [split [string trim [read $handle]] \n]
close $handle
foreach cell $cells {
    select -type Inst -name $cell -highlight 0
}
select -type Net -name eco_clipped_* -highlight 1
save_image -area {20 0 88 30} -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
