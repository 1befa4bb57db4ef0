# ============================================================================
# picture.tcl
# Small layout picture of a checkpoint
# ============================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $view_dir/$master.lef
}
read_db $::env(PICTURE_ODB)

# Power straps and fill hide the cells and wires at this scale
save_image -width 1280 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_PNG)
