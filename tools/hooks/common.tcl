# EXTRACTION RULES
# Estimates on placements and global routes foretell extraction by the
# platform's rules, which read about 0.2 ns worse than the layer values alone.
set_extraction_rules_file -flow $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# CROSSTALK
# No limit asks for buffers against switching neighbours, so repairs add none.
set_signoff_parts -noise_cures 0

# PORT BUFFERS
# The buffers at the ports stay through every repair, as sign-off asks.
set_opt_config -keep_port_buffers 1
