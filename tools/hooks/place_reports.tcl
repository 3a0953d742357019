#------------------------------------------------------------------------------
# place_reports.tcl
# Failing-path table of the placed design
#------------------------------------------------------------------------------
# Each register or port bus that ends a path with under 1.0 ns of setup slack,
# with the share of logic, wire and skew in its worst path.
report_failing_paths -format tsv -slack_max 1.0 -max_count 200 \
  -file ${::report_dir}/${::stage_name}_failing.tsv
