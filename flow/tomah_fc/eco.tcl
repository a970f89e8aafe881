# tomah_fc engineering changes

# No change yet. The routed top read setup +14.0 ps at SS and hold -1.2 ps at
# FF in the flow (run T10), and its changes wait for sign-off's reading of it.
