proc registers {patterns} {
  get_cells -quiet -filter "is_sequential" $patterns
}

group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -from [all_registers] -to [all_outputs]
group_path -name multiply -from [all_registers] -to [registers {g_lane*.u_lane.sum_* g_lane*.u_lane.carry_*}]
group_path -name final_add -from [all_registers] -to [registers {u_buffer.*}]
group_path -name prefix_sum -from [all_registers] -to [registers {u_compaction.p1_* u_compaction.p2_*}]
group_path -name selection -from [all_registers] -to [registers {u_compaction.record_* u_compaction.chunk* u_compaction.remaining*}]
