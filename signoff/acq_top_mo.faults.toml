# RTL COPIES THAT TAKE IDLE FROM THE WRONG SIGNAL
# Each patch changes mo/rtl.patch, and make mo-src then writes the faulty
# copy. The copy itself is not patched, because patch refuses to write
# through the build folder's link. The design's bench reads IDLE at every
# STATUS read, in a test and after it, and with a report held.
[[fault]]
patch = "mo/faults/idle_from_busy.patch"
build = "make mo-src"
fails = "bench:run/test=bist"

[[fault]]
patch = "mo/faults/idle_from_running.patch"
build = "make mo-src"
fails = "bench:run/test=bist"

[[fault]]
patch = "mo/faults/idle_inverted.patch"
build = "make mo-src"
fails = "bench:run/test=workload"

[[fault]]
patch = "mo/faults/idle_without_report.patch"
build = "make mo-src"
fails = "bench:run/test=stall"
