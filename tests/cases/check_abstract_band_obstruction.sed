# Bad input for scripts/check_abstract.py: one M4 obstruction of the lane's
# abstract reaches into the pin band.
/^  OBS$/a\
    LAYER M4 ;\
     RECT  10.0 149.5 20.0 150.12 ;
