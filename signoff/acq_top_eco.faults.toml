# Faults of the release 1.1 bench: RTL copies that take the set at the wrong point.
