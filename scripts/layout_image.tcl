# Picture of a routed layout: LEVEL_DEF, LEVEL_LEFS (list), LEVEL_IMAGE from the environment, for
# openroad -no_splash -exit with QT_QPA_PLATFORM=offscreen
foreach lef $::env(LEVEL_LEFS) {
    read_lef $lef
}
read_def $::env(LEVEL_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
# about 1,600 pixels along the longer side
set pixels [expr {max($width, $height) / [$block getDbUnitsPerMicron] / 1600.0}]
save_image -resolution $pixels $::env(LEVEL_IMAGE)
