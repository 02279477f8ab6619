8383968a3e151d850ebd95d953cff6f2d8a94ab37211067c9cb0013a1e83dd81  build/r1p3/base/change/sbas_uplink.def
605c84be39841b5194ca0a7dc713017f06a6ec32eadf48b35e65c2e836b1910e  build/r1p3/eco85/change/sbas_uplink.def
