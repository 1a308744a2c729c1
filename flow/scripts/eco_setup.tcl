# Setup ECO by sizing, Vt swap, pin swap and cloning. Buffering here builds its trees from
# the incremental global route, which holds no route for the untouched nets, and stopped
# with RSZ-0074 in run lane-21.
repair_timing -setup -setup_margin 5 -max_passes 10 -repair_tns 100 \
  -skip_buffering -skip_buffer_removal
