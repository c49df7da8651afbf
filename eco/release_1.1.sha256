7d296f7c5407b3d35a9868e7690d2cb1bd5691c264f8182e55f57666eab0a7f4  build/pnr/port/final/dstt_port.def
2fca371b682418671b88fc31ba4c3233dfaa5e929c47c0d0d62ba20a2ef145e1  build/pnr/top/final/dstt_top.def
4cfbaeb9a7a7a37662bf69331203ed1affac71056a651f4b6370ddafdde63630  build/pnr/port/final/dstt_port.v
6301ac364ddada04cf4d4bbb825e961d13915b6bc8e20598595d3fc0a473d31f  build/pnr/top/final/dstt_top.v
