# Placement fingerprint of pmon_eco2 of release 1.6, with the repaired RTL and the released slot's pins (final DEF of make on a clean checkout of commit 8222055)
# Every instance's name, master, place and orientation, fillers and taps included, as a sorted
# list's digest with its counts. Written by scripts/eco_fingerprint.py; do not edit.
instances 771590
logic 73217
fillers 695216
taps 3141
macros 16
sha256_all 66d134c27e44cc648071d2962a239b4d3d1eac76af9853f6a53471262e5d24f7
sha256_logic 2d423a21e039cd201a4a1b9d4f94d28a7984ed6f9e66a1d6f820d704b5e5ac3b
sha256_fillers 5d41e68274c9982c3984a6b33d261268a3758ffd0580e47e23b1680826c037a7
sha256_taps c6b3e7909cba91d71b6c6aa4aa79900efb9210953ddd39df9dcd0214d1a15e7a
sha256_macros 8a8a7f90d0f86830ebade46b2b3f1776430cf73859e9a7316f502f4d2bd3cc05
