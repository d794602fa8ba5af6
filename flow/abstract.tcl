# -----------------------------------------------------------------------------
# abstract.tcl    Abstract view of the placed partition
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_placed

# Layers up to the partition's top routing layer are closed over the whole
# outline, so the top routes across it on M7 alone.
write_abstract_lef -bloat_occupied_layers $out_dir/$::env(LAYOUT_TOP).lef
