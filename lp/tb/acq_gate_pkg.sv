package acq_gate_pkg;

  typedef enum int {
    GLITCH, RESET_RUN, BUSY_RUN, BIST_RUN, STOP, COMMAND, READOUT, UNKNOWN, RULES
  } gate_rule_t;

  // SET BY THE GATE CHECKER
  int     gate_checkers = 0;
  longint func_edges = 0;        // clk edges in func from the first rst_n on
  longint stopped_edges = 0;     // of those, edges that reached no gated clock
  int     gate_violations [RULES];
  int     quiet_violations = 0;  // violations past the first three of each rule, not printed

endpackage
