source flow/settings.tcl

set stage [env_or PICTURE_STAGE 4_place]
set picture_dir [file normalize $reports_dir]
read_physical_libraries
read_def $results_dir/$stage.def

# units in highlight colours
set unit_groups {
  0 {u_lane*}
  1 {u_deskew*}
  2 {u_agc*}
  3 {u_store*}
  4 {u_pkt_rx* u_sched* u_report*}
  5 {u_corr*}
  6 {u_est* u_peer*}
  7 {u_*clk_mux* u_core_rst* u_rx_rst* u_rd_rst*}
}

proc draw {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict for {group patterns} $::unit_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          gui::highlight_inst $name $group
          break
        }
      }
    }
  }
  foreach kind {Power Ground Signal Clock} {
    gui::set_display_controls "Nets/$kind" visible false
  }
  gui::fit
  save_image -width 1400 $::picture_dir/$::stage.png

  # congestion needs every cell placed, so the floorplan gets no such picture
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      return
    }
  }
  gui::clear_highlights -1
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -width 1400 $::picture_dir/$::stage\_congestion.png
}

gui::show draw false
