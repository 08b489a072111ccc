# After the signals' detailed route, with the trunk stage: the clock trunk
# must be as the trunk route laid it, and is made routed wire again
if {$::env(WPQ_TRUNK)} {
    trunk_release
}
