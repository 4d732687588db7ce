# Run as: openroad -no_splash -gui -exit scripts/layout_image.tcl, with LAYOUT_DEF and LAYOUT_IMAGE set
# and QT_QPA_PLATFORM=offscreen. LAYOUT_WIDTH sets the picture's width in pixels (default 1600).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# VIEW
# Cells and macros alone: no wires, power grid, fill, obstructions or labels.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Blockages/*" visible false

set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1600}]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
gui::save_image [file normalize $::env(LAYOUT_IMAGE)] \
    [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] $width 0
