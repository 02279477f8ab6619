1a5fb71799a5f5b82849eaee98e2097810d2acd54b1e55ab9b716bd387f7093d  build/r1p5/base/change/sbas_uplink.def
3549b500a6dbcb20663fa2e697dd1b30900e77d7891e951d81d0953d3a0aeb40  build/r1p5/eco85/change/sbas_uplink.def
