2e4b542be432b90ab9d8771590695de4a14f1982a1783d8718285564b2d7b84d  build/r1p5/base/change/sbas_uplink.def
bba8e29cb62b2535b6d4fbec0136689ba7f16780d99be69ec6479683b6e3418a  build/r1p5/eco85/change/sbas_uplink.def
