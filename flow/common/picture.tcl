# ============================================================================
# picture.tcl  Layout picture of a placed level
# ============================================================================

# Run headless (QT_QPA_PLATFORM=offscreen), with DATABASE and PICTURE in the
# environment. The supply grid is left out, since over a placed design it
# hides everything else.
read_db $::env(DATABASE)

save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*Tap* false} \
  $::env(PICTURE)
