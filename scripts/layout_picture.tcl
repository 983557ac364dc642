# Layout picture of one level
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob $platform/lef/fakeram*_256x64.lef $platform/lef/fakeram7_64x256.lef] $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw cells, macros and pins; leave out the supply nets and fill
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  # Optional: highlight the instances whose names match HIGHLIGHT (spare_*),
  # and leave the signal routing out (HIDE_NETS=1) so that they show
  if {[info exists ::env(HIDE_NETS)] && $::env(HIDE_NETS)} {
    gui::set_display_controls "Nets/*" visible false
  }
  if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
    select -type Inst -name $::env(HIGHLIGHT) -highlight 0
  }
  # Or the instances named in HIGHLIGHT_FILE, one a line; each must exist
  if {[info exists ::env(HIGHLIGHT_FILE)] && $::env(HIGHLIGHT_FILE) ne ""} {
    set file [open $::env(HIGHLIGHT_FILE)]
    foreach name [split [string trim [read $file]] "\n"] {
      if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        error "no instance $name in the layout"
      }
      select -type Inst -name $name -highlight 0
    }
    close $file
  }
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / $::env(HEIGHT_PX)}] $::env(PNG)
}
gui::show "draw_picture" false
