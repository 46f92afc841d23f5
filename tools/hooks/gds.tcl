# GDS of the final database, with the kit's cell layouts: write_gds of laypnr
set gds_file [lindex $::hook_args 0]
write_gds -tech $::platform/KLayout/asap7.lyt \
  -cells [glob $::platform/gds/asap7sc7p5t_28_*_220121a.gds] \
  -allow_empty {fakeregfile_.*} $gds_file
