set block $::env(PICTURE_LEVEL)
set def $::env(PICTURE_DEF)
set image $::env(PICTURE_FILE)
source flow/lib.tcl
source flow/$block/setup.tcl

read_lef $kit/lef/asap7_tech.lef
foreach flavor $flavors {
    read_lef $kit/lef/asap7sc7p5t_28_${flavor}.lef
}
foreach macro $macros {
    read_lef $kit/lef/$macro.lef
}
foreach partition $blocks {
    read_lef build/$partition/$partition.lef
}
read_def $def

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $image
