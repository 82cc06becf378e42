# directed benches of the four-pipeline derivative, beside the locked testbench's twelve runs. No
# configuration includes this file in release 1.3: the block is judged with a bench of its own, and a
# release counts only the design's own bench. A review run of the top adds it to its include list;
# make quad-last-way, quad-takeover-follow, quad-queue-latency and quad-mutant-cases run them in CI.

# last free way, on pipeline 0 alone
[[extra_bench]]
top = "exa_last_way_tb"
files = ["build/quad/source/rtl/exa_sync.sv", "build/quad/source/rtl/exa_reset_sync.sv",
         "build/quad/source/rtl/exa_slot_in.sv", "build/quad/source/rtl/exa_steer.sv",
         "build/quad/source/rtl/exa_aging.sv", "build/quad/source/rtl/exa_merge.sv",
         "build/quad/source/rtl/exa_config.sv", "build/quad/source/rtl/exa_timebase.sv",
         "build/quad/source/rtl/exa_time_sync.sv", "build/quad/source/rtl/kasai_exa.sv",
         "build/quad/source/tb/exa_ref_model.sv", "build/quad/source/tb/exa_traffic.sv",
         "quad/tb/exa_last_way_tb.sv"]
inc = ["build/quad/source/tb", "quad/tb"]
timescale = "1ns/1ps"
plusargs = ["+pipe=0"]

# command behind a takeover on every pipeline, since with +pipe the bench still asks for every
# pipeline's variants
[[extra_bench]]
top = "exa_takeover_follow_tb"
files = ["build/quad/source/rtl/exa_sync.sv", "build/quad/source/rtl/exa_reset_sync.sv",
         "build/quad/source/rtl/exa_slot_in.sv", "build/quad/source/rtl/exa_steer.sv",
         "build/quad/source/rtl/exa_aging.sv", "build/quad/source/rtl/exa_merge.sv",
         "build/quad/source/rtl/exa_config.sv", "build/quad/source/rtl/exa_timebase.sv",
         "build/quad/source/rtl/exa_time_sync.sv", "build/quad/source/rtl/kasai_exa.sv",
         "build/quad/source/tb/exa_ref_model.sv", "build/quad/source/tb/exa_traffic.sv",
         "eco/tb/exa_takeover_follow_tb.sv"]
inc = ["build/quad/source/tb", "quad/tb"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# directed cases on the lookup pipeline at the ports, one run each
[[extra_bench]]
top = "exa_pipe_cases_tb"
files = ["build/quad/source/rtl/exa_sync.sv", "build/quad/source/rtl/exa_reset_sync.sv",
         "build/quad/source/rtl/exa_slot_in.sv", "build/quad/source/rtl/exa_steer.sv",
         "build/quad/source/rtl/exa_aging.sv", "build/quad/source/rtl/exa_merge.sv",
         "build/quad/source/rtl/exa_config.sv", "build/quad/source/rtl/exa_timebase.sv",
         "build/quad/source/rtl/exa_time_sync.sv", "build/quad/source/rtl/kasai_exa.sv",
         "build/quad/source/tb/exa_ref_model.sv", "build/quad/source/tb/exa_traffic.sv",
         "quad/tb/exa_pipe_cases_tb.sv"]
inc = ["build/quad/source/tb", "quad/tb"]
timescale = "1ns/1ps"
plusargs = ["+case=threshold_bit", "+case=cleanup_kill", "+case=takeover_repeat", "+case=closing_neighbour",
            "+case=freed_set_again", "+case=freed_sets_pair", "+case=abort_credits", "+case=generation_alias",
            "+case=queue_latency", "+case=held_latency", "+case=held_latency +behind=8 +held_bound=21"]

# cases added for the top's survivors of sign-off 8: a command and its IUs on different slots, and a
# full command set closed and filled again
[[extra_bench]]
top = "exa_mutant_cases_tb"
files = ["build/quad/source/rtl/exa_sync.sv", "build/quad/source/rtl/exa_reset_sync.sv",
         "build/quad/source/rtl/exa_slot_in.sv", "build/quad/source/rtl/exa_steer.sv",
         "build/quad/source/rtl/exa_aging.sv", "build/quad/source/rtl/exa_merge.sv",
         "build/quad/source/rtl/exa_config.sv", "build/quad/source/rtl/exa_timebase.sv",
         "build/quad/source/rtl/exa_time_sync.sv", "build/quad/source/rtl/kasai_exa.sv",
         "build/quad/source/tb/exa_ref_model.sv", "build/quad/source/tb/exa_traffic.sv",
         "quad/tb/exa_mutant_cases_tb.sv"]
inc = ["build/quad/source/tb", "quad/tb"]
timescale = "1ns/1ps"
plusargs = ["+case=slot_crossing", "+case=command_refill"]

