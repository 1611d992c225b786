/^\*D_NET / {
  count++
  dropping = (count % 50 == 0)
}

!dropping {
  print
}

/^\*END/ {
  dropping = 0
}
