# model: pipeline
# expect: link FIFO overflow
# link credit limit one place above the FIFO depth
s/^  if link_count(t) + flight >= LINK_DEPTH then/  if link_count(t) + flight > LINK_DEPTH then/
