33375c22a98b58060b80133cd702a41a76fb2504dc2073f01e78de66cf018897  build/r1p2/base/change/sbas_uplink.def
f728b892e97eee1871c6d692c44eb1e08a9fad55029209b9c379a3c6728c5f2e  build/r1p2/eco85/change/sbas_uplink.def
