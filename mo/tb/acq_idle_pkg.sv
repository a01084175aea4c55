package acq_idle_pkg;

  typedef enum int {
    CLOCKED, REPORT, RESET_HOLD, BIST_HOLD, SCAN, GATES_OPEN, UNKNOWN, RULES
  } idle_rule_t;

  // SET BY THE IDLE CHECKER
  int     idle_checkers = 0;
  longint idle_edges = 0;     // clk edges judged with IDLE at 1
  longint awake_edges = 0;    // and at 0
  int     idle_violations [RULES];

endpackage
