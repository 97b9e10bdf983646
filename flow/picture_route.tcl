read_db $::env(PICTURE_ODB)
gui::show "
  gui::set_display_controls {Layers/M8} visible false
  gui::set_display_controls {Layers/M9} visible false
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::fit
  save_image -resolution 0.25 $::env(PICTURE_PNG)
  exit
" false
