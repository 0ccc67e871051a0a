40aaef7d0e2c966969ab813cb26741aa  build/pnr/results/asap7/schio_fhs/base/6_final.def
