# After the signals' detailed route: the clock trunk must be as the trunk
# route laid it, and is made routed wire again
trunk_release
