# Supplies after placement

# Tie the supply pins of the buffers and the lockup latch that placement added
global_connect
