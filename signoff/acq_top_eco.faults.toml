# RTL COPIES THAT TAKE THE SET AT THE WRONG POINT
# Each patch changes eco/rtl.patch, or the release 1.0 source that it applies
# to, and make eco-src then writes the faulty copy. The copy itself is not
# patched, because patch refuses to write through the build folder's link.
[[fault]]
patch = "eco/faults/pending_at_dwell_start.patch"
build = "make eco-src"
fails = "bench:run/test=commit"

[[fault]]
patch = "eco/faults/report_set_running.patch"
build = "make eco-src"
fails = "bench:run/test=commit"

[[fault]]
patch = "eco/faults/pending_from_committed.patch"
build = "make eco-src"
fails = "bench:run/test=commit"

[[fault]]
patch = "eco/faults/fetch_takes_written_sets.patch"
build = "make eco-src"
fails = "bench:run/test=commit"

# A held report delays the read-out past the next dwell's start.
[[fault]]
patch = "eco/faults/pending_at_readout.patch"
build = "make eco-src"
fails = "bench:run/test=stall"

# Only a dwell that no start fetch follows shows this one.
[[fault]]
patch = "eco/faults/pending_at_next_start.patch"
build = "make eco-src"
fails = "bench:run/test=rst_clk"
