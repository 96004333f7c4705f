# routed layout picture at 8 um a pixel, with the signal wires and the
# power grid shown over the cells
read_db $::env(LAYOUT_ODB)
gui::show "
  gui::fit
  gui::set_display_controls {Instances/Physical/*} visible false
  save_image -resolution 8 $::env(LAYOUT_IMAGE)
  exit
" false
