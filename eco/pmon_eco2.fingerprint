# Placement fingerprint of pmon_eco2 as released in release 1.3 (final DEF of make signoff on commit a5dcfb5)
# Every instance's name, master, place and orientation, fillers and taps included, as a sorted
# list's digest with its counts. Written by scripts/eco_fingerprint.py; do not edit.
instances 778343
logic 70117
fillers 705069
taps 3141
macros 16
sha256_all 017d3458e73fde9360a72530a26c0230376ebd4bf4f01a071d26fccc8b668052
sha256_logic 5c887b7d4a65b40dc6faaedc9218bdda6597513a40c5b2e187b43603186b05a2
sha256_fillers 52be9c3f0876994abfbab75b245bbcdcc59627be3bea921b213048170ddd7434
sha256_taps c6b3e7909cba91d71b6c6aa4aa79900efb9210953ddd39df9dcd0214d1a15e7a
sha256_macros 8a8a7f90d0f86830ebade46b2b3f1776430cf73859e9a7316f502f4d2bd3cc05
