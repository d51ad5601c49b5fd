# Writes a bad copy of a layout: reads SOURCE_DEF, runs CASE_SCRIPT on it and writes
# TARGET_DEF

set platform $::env(PLATFORM_DIR)
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeregfile_32x46.lef]
read_def $::env(SOURCE_DEF)
source $::env(CASE_SCRIPT)
write_def $::env(TARGET_DEF)
