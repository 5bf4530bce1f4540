# model: pipeline
# expect: slot owned twice
# the E3 free-mask read misses a slot free that still waits in its flop
s/^  BYPASS_PENDING_FREE: true;/  BYPASS_PENDING_FREE: false;/
