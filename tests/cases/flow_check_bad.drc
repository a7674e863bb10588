violation type: Short
  srcs: net1 net2
