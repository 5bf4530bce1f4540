# model: pipeline
# expect: wake-up over the limit
# below the base latency of five cycles
s/^  WAKEUP_LIMIT: 9;/  WAKEUP_LIMIT: 4;/
