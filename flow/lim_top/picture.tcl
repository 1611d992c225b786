set stage $::env(TOP_PICTURE_STAGE)
set name [expr {$stage eq "3_place" ? "lim_top_placed" : "lim_top_$stage"}]
read_db results/asap7/lim_top/base/$stage.odb
write_def $name.def

# KLayout draws the picture, since the GUI's image writer is not built here.
# The M8 and M9 mesh would hide the cells, so only M1 to M7 are drawn.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $platform/asap7_tech_1x_201209.lef \
               $platform/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/asap7sc7p5t_28_SL_1x_220121a.lef \
               [file normalize tile_abstract/lim_tile.lef] \
               [file normalize [file join [file dirname [info script]] ../../views/serdes_rx_phy.lef]]]
set draw {
import re
import sys
import klayout.db as db
import klayout.lay as lay
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = sys.argv[3:]
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    if re.match(r"^(M[89]|V[78])\b", layer.current().source_name or ""):
        layer.current().visible = False
    layer.next()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(sys.argv[2], 1800, 1440)
}
exec $::env(PYTHON_EXE) -c $draw $name.def [file normalize $name.png] {*}$lefs
puts "Picture: [file normalize $name.png]"
