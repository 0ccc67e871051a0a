# Faults of release 1.1, each planted in a copy of the project. Both builds patch the copy of the
# RTL and bench again, since the faults reach the 1.1 RTL only through it.

# Release 1.0's behaviour: a frame size write taken without waiting for the lists in flight. The
# patch edits the RTL change in eco/rtl.patch, so it must be made again for each new version of it.
[[fault]]
name = "size_applied_at_once"
patch = "tests/cases/fault_size_applied_at_once.patch"
build = "make eco-src"
fails = "bench:run/test=intake_burst,seed=8,next=size_changes,next_seed=19"

# First beat of a popped list 8 cycles after the pop: the payload accept seen a cycle late. The
# bench's pop-to-first-beat check must be what catches it, so one run in the simulator is judged
# by that check's message.
[[fault]]
name = "frames_accept_late"
patch = "tests/cases/fault_frames_accept_late.patch"
build = "make eco-src"
command = "make eco-bench-run BENCH_RUN='+test=short_frames +seed=7'"
says = "ERROR pop to first beat:"
