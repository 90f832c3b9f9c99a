# the base layouts of release 1.1 (70d6a25), make floorplan GRADE=6400 and make final GRADE=6400,
# GRADE=7200 in a clean clone, 2026-12-21; written by: python3 eco/base_sums.py GRADE STEM
6400 def a11c01c51176235c0bdf0467f6605b078c8db959ed77d9834a8416dd6a510144
6400 netlist a4b2b53abee84ae52bd4abab66450f28c7aecd5fdeda48832b88deb9b6ed5f05
6400 gds a7877893c6b3dc31d5fb9c569d845b25b235acfb851ff4d5cba8a68b83a67f76
7200 def 34931134a514082afc807b58e583680341355dec3706a6f9595787c6fe70b7ae
7200 netlist 3699738602a6cdaa8202be5ff4824807948abff1ba8dc1a2bbd617270a02ef9d
7200 gds a82bf5b6ccf0b8a45feacd9e74f7f23033af737ecaf5e1f8ee0c986a72d7cb27
