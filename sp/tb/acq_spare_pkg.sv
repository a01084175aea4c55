package acq_spare_pkg;

  // SET BY THE BOUND CHECKERS
  int engine_checkers = 0;   // March C- engines with a checker
  int engine_results = 0;    // tests that an engine completed and the checker judged
  int engines_injected = 0;  // of those, tests run with inject
  int control_checkers = 0;  // partition control units with a checker
  int sweep_resets = 0;      // resets that met a partition in mid-sweep
  int drain_checkers = 0;
  int drains = 0;            // partition clock stops judged after a read-out

endpackage
