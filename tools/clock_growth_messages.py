# ============================================================================
# clock_growth_messages.py : tree-step log lines read by the growth study
# ============================================================================

import re

SINKS = re.compile(r'Clock net "\w+" has (\d+) sinks')
BUFFERS = re.compile(r"Created (\d+) clock buffers")
LEAF_BUFFERS = re.compile(r"Leaf buffers (\d+)")
LATENCY = re.compile(r"Latency ([\d.]+) - ([\d.]+) ps")
REGISTER_SLEW = re.compile(r"largest slew at a register ([\d.]+)")
WALL = re.compile(r"clock_tree_synthesis: wall ([\d.]+) s")

# The tree waits, by up to this many ps.
WAITS = re.compile(r"CTS-0957\] \D+(\d+) ps")
# It does not wait, and names this clock gate.
NAMED_GATE = re.compile(r"CTS-0930\] .* to (\S+?)(?:\.u_cell)?\.(?: |$)", re.M)
