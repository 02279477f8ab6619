d874f74743b19aa7655d24e6003686abb2c36f1f9ee49b8a3388e18ef333af0b  build/r1p4/base/change/sbas_uplink.def
683f6e968049f978b7be6c548814977b700d595be9f1284696870be3a6128da4  build/r1p4/eco85/change/sbas_uplink.def
