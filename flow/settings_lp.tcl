# RELEASE 1.2
# Most register banks sit behind clock gates, each with a tree of its own.
set cts_sinks_through_gates 1
