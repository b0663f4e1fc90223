# Registers that the fine step patch changes, by the first name of each
# register's output in the generic netlist: the pair shift, the new field and
# the response word bits that read it back.
adapter.pair_step[0]
adapter.pair_step[1]
adapter.pair_step[2]
adapter.pair_step[3]
adapter.step_fine[0]
adapter.step_fine[1]
adapter.step_fine[2]
adapter.step_fine[3]
lane_response_word[10]
lane_response_word[11]
lane_response_word[8]
lane_response_word[9]
