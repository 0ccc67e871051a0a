# Faults of this block, each planted in a copy of the project

# A memory clock gate that opens a cycle late (release 2.0's clock gating)
[[fault]]
name = "memory_gate_late"
patch = "tests/cases/fault_memory_gate_late.patch"
fails = "bench"

# A memory clock gate held open: the memories clocked in every cycle, which the gates' assertions catch
[[fault]]
name = "memory_gate_open"
patch = "tests/cases/fault_memory_gate_open.patch"
fails = "bench"

# The list memory's read gate a cycle late (the two-port memory's gates)
[[fault]]
name = "memory_read_gate_late"
patch = "tests/cases/fault_memory_read_gate_late.patch"
fails = "bench"

# Release 1.0's behaviour: a frame size write taken without waiting for the lists in flight
[[fault]]
name = "size_applied_at_once"
patch = "tests/cases/fault_size_applied_at_once.patch"
fails = "bench:run/test=intake_burst,seed=8,next=size_changes,next_seed=19"

# First beat of a popped list 8 cycles after the pop: the payload accept seen a cycle late. The
# bench's pop-to-first-beat check must be what catches it, so one run in the simulator is judged
# by that check's message.
[[fault]]
name = "frames_accept_late"
patch = "tests/cases/fault_frames_accept_late.patch"
command = "make bench-run BENCH_RUN='+test=short_frames +seed=7'"
says = "ERROR pop to first beat:"

# Descriptor write queue overflow: desc_tready without the queue room term (S1)
[[fault]]
name = "intake_no_queue_room"
patch = "tests/cases/fault_intake_no_queue_room.patch"
fails = "bench"

# The same queue overflow, against a walker that holds one bank in every cycle
[[fault]]
name = "intake_no_queue_room_unit"
patch = "tests/cases/fault_intake_no_queue_room.patch"
command = "make queue-check"
says = "FAIL  write queue: a push found all 16 entries held"

# Gray bits of the air time skewed past the core sample window: the 600 ps bound removed (S4). The slack
# check extracts and times the whole layout twice, so this fault runs only for a release.
[[fault]]
name = "gray_bus_unbounded"
patch = "tests/cases/fault_gray_bus_unbounded.patch"
fails = "slack:setup/func/SS"
release = true

# Metastable air time in the core: one stage of the Gray synchronizer removed. The build synthesizes
# the faulty copy and writes its netlist as a DEF, which the patch names in place of the layout's.
[[fault]]
name = "gray_sync_one_stage"
patch = "tests/cases/fault_gray_sync_one_stage.patch"
build = "make netlist-def SYNTH_THREADS=4"
fails = "crossings:synchroniser/u_airtime.air_gray*"

# First beat of a popped list 8 cycles after the pop: the pop permission allows one beat too many
[[fault]]
name = "builder_pop_beats"
patch = "tests/cases/fault_builder_pop_beats.patch"
fails = "bench:run/test=random,seed=1,next=drop_walk,next_seed=22"

# Release 2.0's behaviour: the reset values applied under the list claimed at a cfg reset's first edge
[[fault]]
name = "cfg_reset_at_pop"
patch = "tests/cases/fault_cfg_reset_at_pop.patch"
fails = "bench:run/test=sorter_fill,seed=6,next=cfg_reset_at_pop,next_seed=21"

# Release 3.0's walker: a dropped list walked one frame a cycle, so the list behind it is dropped as late
[[fault]]
name = "walker_drop_per_frame"
patch = "tests/cases/fault_walker_drop_per_frame.patch"
fails = "bench:run/test=random,seed=1,next=drop_walk,next_seed=22"
