# model: messages
# expect: task started before a task it depends on completed
# dependency check without write after read
s/^  if n.out = e.in0 then/  if false then/
