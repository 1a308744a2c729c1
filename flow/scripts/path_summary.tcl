# Worst setup path to each failing endpoint of a placed level, as JSON for path_summary.py
source flow/scripts/open.tcl
read_db $::env(SUMMARY_DB)
read_level_sdc
set_level_layers
estimate_parasitics -placement
report_checks -format json -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 \
  > $::env(SUMMARY_JSON)
