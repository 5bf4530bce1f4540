# model: messages
# expect: stale completion taken
# a completion from before a core reset still arrives after the sweep
s/^  STALE_BEFORE_READY: true;/  STALE_BEFORE_READY: false;/
