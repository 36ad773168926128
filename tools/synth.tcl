# Synthesis of one level

# Read the arguments
if {[llength $argv] < 6} {
  puts stderr "usage: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS MACRO_LIB..."
  exit 2
}
lassign $argv top file_list sdc out_dir threads
set macro_libs [lrange $argv 5 end]
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, RVT first so that flops and clock cells take it
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  puts "synth: reading $vt SS Liberty"
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                     $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                     $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                     $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Read the SRAMs last, since the first library sets the units
foreach lib $macro_libs {
  puts "synth: reading $lib"
  read_liberty $lib
}

# Bar the small cells, as the platform does, and every register that has no
# scan twin. Scan flops and latches come in after synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks with the kit's integrated clock gate
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Read the sources
set sources {}
foreach line [split [string trim [read [set channel [open $file_list]]]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $channel
puts "synth: [llength $sources] source files, top $top"
read_rtl -top $top {*}$sources

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Build the netlist
puts "synth: synthesizing $top"
synthesize -stages $out_dir/stages

# Write the netlist and the hints for equivalence
write_netlist $out_dir/synth.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

# Report cells and timing
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
puts "synth: wrote $out_dir/synth.v"
