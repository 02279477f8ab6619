0b5992b917a0b8b0ddcdead4ad70a50d1b6bbdb949e02c6565483de5f17d414a  build/r1p1/base/change/sbas_uplink.def
c1bbba1b45ce856702b2b17d5df698e36b50c9175c0c073858fa7e9ac4e2a364  build/r1p1/eco85/change/sbas_uplink.def
