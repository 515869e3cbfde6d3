# Placement fingerprint of pmon_eco2 of release 1.6, with the repaired RTL (final DEF of make at commit d380168)
# Every instance's name, master, place and orientation, fillers and taps included, as a sorted
# list's digest with its counts. Written by scripts/eco_fingerprint.py; do not edit.
instances 773602
logic 71432
fillers 699013
taps 3141
macros 16
sha256_all 9be806e72087f68409e9f341fc76f3cbac68526290a3b8cc70366b2fdbfc9cfe
sha256_logic c27d3aed6070bbb5a1c99eab475df920f47b019ea508f7ed9b29a60fbafa14d0
sha256_fillers ef769dd6b9c31d415e8739f168851ce128eadb018df1bebea6e774e673c7e39e
sha256_taps c6b3e7909cba91d71b6c6aa4aa79900efb9210953ddd39df9dcd0214d1a15e7a
sha256_macros 8a8a7f90d0f86830ebade46b2b3f1776430cf73859e9a7316f502f4d2bd3cc05
