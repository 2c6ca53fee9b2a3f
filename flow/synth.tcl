# Synthesis of bojnurd_ims at the slow corner, flat for the flow or hierarchical for a count by unit

yosys -import

set top bojnurd_ims
set frame_len [expr {[info exists ::env(FRAME_LEN)] ? $::env(FRAME_LEN) : 32}]
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]
set out_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set tech_dir build/tech
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Logic maps to LVT and RVT at the slow corner. SLVT is left to timing repair, which keeps it under
# the specification's share. Flops come from the LVT library alone.
set logic_libs [list $tech_dir/lib/asap7sc7p5t_L_SS.lib $tech_dir/lib/asap7sc7p5t_R_SS.lib]
set flop_lib $tech_dir/lib/asap7sc7p5t_L_SS.lib
set macro_libs {}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeram7_256x32} {
  lappend macro_libs $kit/lib/NLDM/$macro.lib
}

# DFFHQx4 has no scan twin, so every flop must become a DFFHQN that scan insertion can swap.
set dont_use {}
foreach pattern {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*} {
  lappend dont_use -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $logic_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# sources from design.json, or the RTL_FILES that make passes
package require json
set fh [open design.json]
set design [json::json2dict [read $fh]]
close $fh
set sources [dict get $design files]
if {[info exists ::env(RTL_FILES)]} {
  set sources [split [string trim $::env(RTL_FILES)]]
}
set includes {}
foreach dir [dict get $design inc] {
  lappend includes -I $dir
}
set slang_args [list -D SYNTHESIS --top $top -G FRAME_LEN=$frame_len --ignore-assertions {*}$includes]
if {$hierarchical} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top

# Registers whose names end in _copy duplicate another register on purpose, one copy for each place
# that reads it (rtl/ims_floor.sv, the rank lanes' settings and marks). Synthesis would merge equal
# registers into one, so their flops are kept.
set copies [tee -q -s result.string select -list w:*_copy %ci1 c:* %i]
if {[string trim $copies] eq ""} {
  error "synth: no register named *_copy"
}
setattr -set keep 1 w:*_copy %ci1 c:* %i

# Register arrays are mapped to flops here, word by word, so that each flop keeps its RTL name
# (line[2][28]). Left to synth, the memory passes widen a delay line into fewer, wider words, in which
# line[0][100] holds line[2][28], and fold address registers into the read ports. The RTL comparison
# then could not pair those flops once scan flops had been swapped in.
memory -nordff -nowiden

# generic synthesis
if {$hierarchical} {
  # The top's own instances stay whole, with everything below them flattened into them.
  foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
    if {[regexp [format {\$%s\.u_[a-z0-9_]+$} $top] $module]} {
      setattr -mod -set keep_hierarchy 1 $module
    }
  }
  flatten
  synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v
} else {
  synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
}

# Flops are named after the register bit they hold, so equivalence and scan scripts find them.
splitnets
yosys rename -wire -move-to-cell t:*DFF*
opt_clean -purge

# technology mapping
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero
set constraints $out_dir/abc.constr
set fh [open $constraints w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_L"
puts $fh "set_load 3.9"
close $fh

# ABC's default script turned the prefix adders back into carry chains, so the delay-biased mapper
# (map -B) is used instead, at about 17% more area.
set script $out_dir/abc.script
set fh [open $script w]
puts $fh "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $fh
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -constr $constraints -script $script {*}$liberty_args {*}$dont_use
opt_clean -purge

# ties and pass-through nets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
splitnets
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# reports and netlist
set stat_args {}
foreach lib [concat $logic_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
if {$hierarchical} {
  tee -o $out_dir/cells_by_unit_$frame_len.rpt stat -top $top {*}$stat_args
} else {
  tee -o $out_dir/check.rpt check -mapped -assert
  tee -o $out_dir/cells.rpt stat {*}$stat_args
  write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
}
