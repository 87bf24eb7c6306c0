# ------------------------------------------------------------------
# settings.tcl  registers and names of the release 1.2 mapping
# ------------------------------------------------------------------

set model_register    {update.conditional_enable$_DFFE_PP_}
set target_register   {update.working_target[4]$_DFFE_PP_}
set pop_register      {lookup.f2_slot_pop[%d]$_DFFE_PP_}
set push_register     {lookup.f2_slot_push[%d]$_DFFE_PP_}
set type_slot_register {lookup.f2_slot_type[%d]$_DFFE_PP_}
set taken_register    {lookup.f2_slot_taken[0]$_DFFE_PP_}
set type_register     {inflight.entry[0].stored_prediction[%d]$_DFF_P_}
set type_first_bit    49

set disable_name      tail_call_disable
set clock_leaf_match  clknet_leaf_*_clk
