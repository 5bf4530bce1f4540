# model: pipeline
# expect: wake-up over the limit
# six cycles is the base latency, so a passed-over task pushes a woken one past it
s/^  WAKEUP_LIMIT: 9;/  WAKEUP_LIMIT: 6;/
