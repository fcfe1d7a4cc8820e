set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeregfile_32x46 fakeram_256x64} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Supply straps, pin markers and names would hide the cells at this scale.
save_image -width 1600 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Shape Types/Pins} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(PICTURE_PNG)
