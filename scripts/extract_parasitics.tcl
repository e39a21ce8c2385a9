# ------------------------------------------------------------------
# extract_parasitics.tcl  Fingerprinted SPEF of one routed DEF
# ------------------------------------------------------------------

set def   $::env(EXTRACT_DEF)
set spef  $::env(EXTRACT_SPEF)
set rules $::env(EXTRACT_RULES)
set rc    $::env(EXTRACT_RC)

proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}

# The old pair goes first and the fingerprint is written last, so that a run
# that stops halfway leaves no SPEF that a check would take.
file delete -force $spef $spef.sha256
set def_hash [sha256 $def]

# ------------------------------------------------------------------
# Design and views
# ------------------------------------------------------------------

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
foreach lib $::env(EXTRACT_LIBS) {
    read_liberty $lib
}
read_def $def

if {[sha256 $def] ne $def_hash} {
    puts "ERROR: $def changed while it was read"
    exit 1
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# The platform's RC settings give the cut layers their via resistance, which the
# technology LEF leaves at zero.
source $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef

if {![file exists $spef] || [file size $spef] == 0} {
    puts "ERROR: no parasitics were extracted from $def"
    exit 1
}

# ------------------------------------------------------------------
# Fingerprint
# ------------------------------------------------------------------

set handle [open $spef.sha256.part w]
puts $handle [format "%-6s %s  %s" def   $def_hash [file normalize $def]]
puts $handle [format "%-6s %s  %s" rules [sha256 $rules] [file normalize $rules]]
puts $handle [format "%-6s %s  %s" rc    [sha256 $rc] [file normalize $rc]]
puts $handle [format "%-6s %s  %s" spef  [sha256 $spef] [file normalize $spef]]
close $handle
file rename -force $spef.sha256.part $spef.sha256
puts "parasitics of $def written to $spef"
