# Drops every instance whose master matches the pattern in cells.
$1 ~ cells {
  skipping = 1
}

skipping {
  if ($0 ~ /\);[ \t]*$/) {
    skipping = 0
  }
  next
}

{ print }
