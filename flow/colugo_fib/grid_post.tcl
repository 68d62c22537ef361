# Supply metal of the top that pdngen cannot lay, added right after it at the floorplan stage (POST_PDN_TCL), in the
# database that the stage has loaded. None of it lies on a signal layer of the top, whose signals stop at M7:
# - M8 straps over the partitions, joined to the M9 straps above them (flow/colugo_fib/grid_m8.tcl);
# - the partitions' stacked vias narrowed to the 640 nm width limit of M7 (flow/colugo_fib/stack_vias.tcl, rule
#   M7.W.2), since pdngen's stacks with every cut under a 1.6 um strap land 1.542 um wide on M7;
# - more cuts in those narrowed stacks from M7 to M8 and M8 to M9, within the same M7 landings
#   (flow/colugo_fib/stack_cuts.tcl), which the static drop needs once the stacks are narrow.
# Each script checks its own result and stops the stage with an error if it finds the grid not as it expects.
# each script in a scope of its own, since their variables share names
set ::grid_m8_trial 1
set ::stack_vias_trial 1
set ::stack_cuts_trial 1
foreach script {grid_m8 stack_vias stack_cuts} {
  apply {{path} {source $path}} flow/colugo_fib/$script.tcl
}
puts "grid_post: M8 straps, narrowed stacks and their added cuts in the floorplan's grid"
