lassign $argv netlist stages work
set top $::env(TOP)

# the checker refuses links and inputs beside its job, so the inputs go one folder below the real path
file mkdir $work/in
set work [exec realpath $work]
set in $work/in
file delete -force $in/stages
file copy $stages $in/stages

# netlist copy without scan_out, whose drivers stay on a plain wire
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*\\);" $text header]} {
  error "no module $top in $netlist"
}
set head [string range $text {*}$header]
regsub {,\s*scan_out\M|\mscan_out\s*,} $head {} head
set text [string replace $text {*}$header $head]
if {![regsub {\moutput\s*(\[[^\]]*\])?\s*scan_out\s*;} $text {wire \1 scan_out;} text]} {
  error "no output scan_out in $netlist"
}
set file [open $in/net.v w]
puts -nonewline $file $text
close $file

# reference from the RTL, mapped as in synthesis
set synth_libs [lmap lib $::env(SYNTH_LIBS) { file normalize $lib }]
exec gatesyn ref --top $top {*}[concat {*}[lmap lib $synth_libs { list --lib $lib }]] -G WINDOW_DEPTH=$::env(WINDOW_DEPTH) \
  --ignore-assertions --remove-port scan_out --findings $in/ref.findings -o $in/ref.v {*}$::env(RTL_FILES) >@ stdout 2>@ stderr

# an x in the reference may take any value only where the findings show one
set file [open $in/ref.findings]
set findings [read $file]
close $file
set loose [regexp -line {^(x|undriven|full_case|parallel_case|z)\M} $findings]
if {$loose} {
  puts "reference findings that free the checker at x:"
  puts [join [lsearch -all -inline -regexp [split $findings \n] {^(x|undriven|full_case|parallel_case|z)\M}] \n]
}

# job, with every flavour that a placed or routed netlist may hold
set libs [lmap lib $::env(EQUIV_LIBS) { file normalize $lib }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$loose ? "dont_care" : "free"}]"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'hclk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {rst_n: 0, hresetn: 0}"
puts $job "reset_cycles: 4"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
