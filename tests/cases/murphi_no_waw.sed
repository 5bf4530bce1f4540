# model: messages
# expect: task started before a task it depends on completed
# dependency check without write after write, with every input moved by DMA
s/^  return n.out = e.out;/  return false;/
s/^    hit := lookup & hit_allowed(i, hint);/    hit := false;/
