# Late paths by register, with where their time goes: report_failing_paths of laypnr
set stage [lindex $::hook_args 0]
report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $::report_dir/$stage.failing.tsv
