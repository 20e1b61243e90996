# Router's check of an area of a routed database

# The route step runs this in a session of its own: in the routing session
# the checker keeps the router's view, where the held nets are special, and
# found none of the corner-spacing markers that a fresh session found.
read_db $::env(ITP_ECO_CHECK_DB)
set_thread_count $::env(ITP_ECO_CHECK_THREADS)
drt::check_drc -box $::env(ITP_ECO_CHECK_BOX) -output_file $::env(ITP_ECO_CHECK_REPORT)
