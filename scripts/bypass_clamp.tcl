# Copy of a database with one clamp bypassed

source $::env(FLOW_SETUP)
set stage bypass
set source_stage $::env(BYPASS_STAGE)
set target_dir $::env(BYPASS_DIR)
set clamp_name $::env(BYPASS_CLAMP)
read_stage_db $source_stage

# Move every load of the clamp's output onto its switched input
set clamp [[block] findInst $clamp_name]
if {$clamp eq "NULL"} {
  fail "no clamp $clamp_name"
}
set switched_net [[$clamp findITerm A] getNet]
set clamped_net [[$clamp findITerm Y] getNet]
set moved {}
foreach iterm [$clamped_net getITerms] {
  if {[$iterm getInst] ne $clamp} {
    $iterm disconnect
    $iterm connect $switched_net
    lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $moved] == 0} {
  fail "$clamp_name drives no cell"
}
stage_log "$clamp_name bypassed: [join $moved {, }] now on [$switched_net getName]"

file mkdir $target_dir
write_db [file join $target_dir $source_stage.odb]
write_def [file join $target_dir $source_stage.def]
