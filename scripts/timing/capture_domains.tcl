# Functional clock domain of every register of the flat design, for the capture-cycle report

source [file join [file dirname [info script]] common.tcl]

run_check "clock domains of the flat design, mode func" {
  load_design
  read_constraints [setting TIMING_SDC] 0

  # The sixteen lane clocks are one domain here, since no path joins two of them.
  set out [open [setting TIMING_DOMAINS] w]
  set counts {}
  foreach clock [all_clocks] {
    set domain [regsub {^lane\d+_clk$} [get_name $clock] lane]
    foreach cell [all_registers -clock $clock -cells] {
      puts $out "[get_full_name $cell] $domain"
      dict incr counts $domain
    }
  }
  close $out
  dict for {domain count} $counts {
    say [format "%-8s %7d registers" $domain $count]
  }
  foreach domain {core_clk hclk lane} {
    judge [dict exists $counts $domain] "registers found in the $domain domain"
  }
}
