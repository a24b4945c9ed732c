# che layout picture of a stage's DEF (PICTURE_STAGE: placed or final)

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(PICTURE_STAGE)
foreach lef $lef_files {
  read_lef $lef
}
read_def $build/$stage.def

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $build/$stage.png
