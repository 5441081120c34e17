# Timing model fixes

# laypnr's write_timing_model puts ways_through, an attribute of its own that is not in Liberty,
# on the pins of combinational arcs (rst_n to the ready outputs, through the clear). OpenSTA
# ignores it, and other Liberty readers can refuse it, so each model drops it once written.
clean_timing_model = sed -i '/^ *ways_through : /d' $(1) && ! grep -q 'ways_through' $(1)
