read_db results/asap7/lim_top/base/2_floorplan.odb
write_def lim_top_floorplan.def

# KLayout draws the picture, since the GUI's image writer is not built here.
set lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               [file normalize tile_abstract/lim_tile.lef] \
               [file normalize [file join [file dirname [info script]] ../../views/serdes_rx_phy.lef]]]
set draw {
import sys
import klayout.db as db
import klayout.lay as lay
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = sys.argv[3:]
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(sys.argv[2], 1600, 1400)
}
exec $::env(PYTHON_EXE) -c $draw lim_top_floorplan.def [file normalize lim_top_floorplan.png] {*}$lefs
puts "Picture: [file normalize lim_top_floorplan.png]"
