# routing
export SKIP_REPORT_METRICS = 1
