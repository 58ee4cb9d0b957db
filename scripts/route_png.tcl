# ============================================================================
# route_png.tcl   picture of a routed database for the run records
# ============================================================================

# QT_QPA_PLATFORM=offscreen IN_DB=build/flow/5_2_route.odb OUT_PNG=runs/NAME.png \
#     openroad -no_init -exit scripts/route_png.tcl

read_db $::env(IN_DB)
save_image -resolution 3.0 -display_option {Layers/li1 false} $::env(OUT_PNG)
