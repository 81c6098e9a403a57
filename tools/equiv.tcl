#!/usr/bin/env tclsh

if {[llength $argv] < 5} {
  puts stderr "usage: equiv.tcl FOLDER NETLIST STAGES TOP LIBERTY.."
  exit 1
}
lassign $argv folder netlist stages top
set libraries [lrange $argv 4 end]

foreach path [concat [list $netlist $stages] $libraries] {
  if {![file exists $path]} {
    puts stderr "equiv: $path is missing"
    exit 1
  }
}

# netlist without the scan outputs, which the reference leaves out too
set handle [open $netlist]
set text [read $handle]
close $handle
set header_end [string first ";" $text [string first "module $top" $text]]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\s*\)} $header ")" header] && ![regsub {\mscan_out\s*,\s*} $header "" header]} {
  puts stderr "equiv: no port scan_out in module $top of $netlist"
  exit 1
}
set body [string range $text $header_end+1 end]
if {![regsub {output\s+(\[\d+:\d+\]\s*)?scan_out\s*;} $body {wire \1scan_out;} body]} {
  puts stderr "equiv: no declaration of scan_out in $netlist"
  exit 1
}
file mkdir $folder/in
set handle [open $folder/in/net.v w]
puts -nonewline $handle $header$body
close $handle

file delete -force $folder/in/stages
file copy $stages $folder/in/stages

# an x in the reference may take any value where the findings show one
set golden_x free
if {[file exists $folder/in/ref.findings]} {
  set handle [open $folder/in/ref.findings]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)} $line -> kind] && $kind in {x undriven full_case parallel_case}} {
      set golden_x dont_care
    }
  }
  close $handle
}

set threads 4
if {[info exists env(EQUIV_THREADS)]} {
  set threads $env(EQUIV_THREADS)
}

# the job
set quoted [lmap path $libraries { format '%s' [file normalize $path] }]
set lines [list \
  "input_paths:" \
  "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
  "  - \['in/net.v', 'in/ref.v.boxes'\]" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: \[[join $quoted {, }]\]" \
  "mode: replace" \
  "golden_x: $golden_x" \
  "coarse_cells: true" \
  "clock: \['core_clk', 'rx0_clk', 'rx1_clk', 'rx2_clk', 'rx3_clk', 'scan_clk'\]" \
  "constants: {scan_en: 0, scan_mode: 0}" \
  "control_rule: off" \
  "hints: \['in/stages'\]" \
  "budget_wall_s: 3600" \
  "threads: $threads" \
  "report_json: report.json" \
  "log_file: eqcheck.log"]
set handle [open $folder/job.yaml w]
puts $handle [join $lines "\n"]
close $handle
