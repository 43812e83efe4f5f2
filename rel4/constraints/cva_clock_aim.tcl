# Release 4.0 clock transition aim

# The layout aims 10 ps under the 70 ps limit, which release 3.0 met exactly, because
# sign-off's extraction can read the mouth feeds slower than the router's.
set_max_transition -clock_path 60 [all_clocks]
