# A constraint file that times nothing: the synthesis stage's endpoint step must fail on it
create_clock -name other -period 1000 [get_ports nonexistent_port]
