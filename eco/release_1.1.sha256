7d296f7c5407b3d35a9868e7690d2cb1bd5691c264f8182e55f57666eab0a7f4  build/pnr/port/final/dstt_port.def
2fca371b682418671b88fc31ba4c3233dfaa5e929c47c0d0d62ba20a2ef145e1  build/pnr/top/final/dstt_top.def
