# Layout picture of the final DEF, drawn by openroad with QT_QPA_PLATFORM=offscreen

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $build/final.def

# Cells, macros and the clock tree. Signal and supply wires would cover everything else.
save_image -width 1200 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock true} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option [list "Misc/Instances/Names" false] \
  $build/layout.png
