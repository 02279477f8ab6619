f2793acb7dfd06cc2f566ae61fb690cf53c1439b37fff026a166389d01260b33  build/final/sbas_uplink.def
efd345533a8796f389f178414c114d3c29faac92d64ef31d030b5da31d95a548  build/eco85/round1/sbas_uplink.def
