# Wrappers around the kit's RVT cell models, which are the only behavioural
# models it ships: each cell of threshold flavour vt becomes a module that
# instantiates its RVT twin. With delayed=1, flip-flops get a _delayed module
# whose outputs change 10 ps after the clock, and for vt R only those are
# written, since the RVT modules exist already.
function flush(    flop, body, count, list, conns, i, pin) {
  if (name == "") return
  flop = (name ~ /^(DFF|SDF)/)
  if (delayed && vt == "R" && !flop) { name = ""; return }
  if (!(delayed && flop)) {
    printf "module %s_ASAP7_75t_%s (%s);\n%s  %s_ASAP7_75t_R u_cell (%s);\nendmodule\n\n", name, vt, ports, decls, name, ports
    name = ""
    return
  }
  printf "module %s_ASAP7_75t_%s_delayed (%s);\n%s", name, vt, ports, decls
  body = ports
  gsub(/[ \t]/, "", body)
  count = split(body, list, ",")
  conns = ""
  for (i = 1; i <= count; i++) {
    pin = list[i]
    if (pin ~ /^Q/) {
      printf "  wire %s_model;\n  assign #0.01 %s = %s_model;\n", pin, pin, pin
      conns = conns (conns == "" ? "" : ", ") "." pin "(" pin "_model)"
    } else {
      conns = conns (conns == "" ? "" : ", ") "." pin "(" pin ")"
    }
  }
  printf "  %s_ASAP7_75t_R u_cell (%s);\nendmodule\n\n", name, conns
  name = ""
}

/^module [A-Za-z0-9_]+_ASAP7_75t_R/ {
  flush()
  line = $0
  sub(/^module /, "", line)
  name = line
  sub(/_ASAP7_75t_R.*/, "", name)
  ports = ""
  if (line ~ /\(/) {
    ports = line
    sub(/^[^(]*\(/, "", ports)
    sub(/\).*/, "", ports)
  }
  decls = ""
  reading = 1
  next
}

reading && /^[ \t]*(input|output)[ \t]/ {
  decl = $0
  sub(/^[ \t]*/, "", decl)
  decls = decls "  " decl "\n"
  next
}

reading && /^[ \t]*$/ { next }

reading { reading = 0 }

END { flush() }
