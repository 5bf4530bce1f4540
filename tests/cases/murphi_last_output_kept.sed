# model: messages
# expect: in0 not current
# a completion that rewrites a range leaves other PEs' copies marked fresh
/if pe\[q\].last_out.range = out then/{n;s/undefine pe\[q\].last_out;/pe[q].last_out := pe[q].last_out;/}
