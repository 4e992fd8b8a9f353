read_db $env(PICTURE_ODB)

# Cell density shows the logic columns and the spine; supply wires and cell outlines would
# only add noise at this size.
save_image -width 640 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $env(PICTURE_PNG)
