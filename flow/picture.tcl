source $::env(TECH_SETUP)
read_lef $tech(tech_lef)
foreach file [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $file
}
read_def $::env(PICTURE_DEF)
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
