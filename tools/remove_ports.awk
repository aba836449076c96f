BEGIN {
  count = split(ports, names, " ")
  for (i = 1; i <= count; i++) {
    drop[names[i]] = 1
  }
}

# MODULE HEADER
state == 0 && /^module / {
  state = 1
  header = ""
}
state == 1 {
  header = header " " $0
  if (header !~ /\);/) {
    next
  }
  state = 2
  start = index(header, "(")
  stop = index(header, ");")
  head = substr(header, 2, start - 1)
  count = split(substr(header, start + 1, stop - start - 1), list, ",")
  kept = ""
  for (i = 1; i <= count; i++) {
    name = list[i]
    gsub(/[ \t]/, "", name)
    if (!(name in drop)) {
      kept = kept (kept == "" ? "" : ",\n    ") name
    }
  }
  print head kept ");"
  next
}

# PORT DECLARATIONS
state == 2 && /^ *output / {
  name = $NF
  sub(/;$/, "", name)
  if (name in drop) {
    sub(/output/, "wire")
  }
}

{ print }
