# Parasitics of a routed stage

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(OUT)
set stage $::env(STAGE)
set_thread_count $::env(NUM_THREADS)

# Extract in a session of its own, because extraction drops the router's patches from the
# wires, and a database routed again after that holds non-orthogonal wires (DRT-1010).
read_kit [design_macros $design] $blocks slow
read_db $out/$stage.odb
write_spef_corners $out $stage
