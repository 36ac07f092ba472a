# Clock tree figures of a stage, for reading the run; the project's clock checks are separate scripts.
set clock_report $out_dir/reports/${stage}_clock.txt
close [open $clock_report w]
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $clock_report
  report_clock_latency -scenes $corner -digits 1 >> $clock_report
}
