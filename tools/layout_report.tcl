# congestion figures from laypnr's global router and its routability forecast
# laypnr prints its overflow as GRT-9038, the share of the die above capacity as GRT-9011 and the
# forecast of a first detailed route as GRT-9041; check_routability is laypnr's own command.
proc route_figures {reports} {
  tee -variable route_log \
    [list global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose]
  tee -variable forecast_log [list check_routability -allow_congestion -report_file $reports/crowded.rpt]
  set overflow [lindex [regexp -all -inline -line {Overflow: (\d+) tracks} $route_log] end]
  set hot_share [lindex [regexp -inline {([0-9.]+)% of the die is above 100%} $route_log] 1]
  set forecast [expr {[string match "*will route*" $forecast_log] ? 0 : "NA"}]
  regexp {leaves (\d+) violations} $forecast_log -> forecast
  dict create overflow_tracks $overflow die_share_over_capacity_pct $hot_share \
    forecast_route_violations $forecast
}
