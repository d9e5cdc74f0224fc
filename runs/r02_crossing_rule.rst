r02: crossing flips in the model's workload
===========================================

Run: ``python3 model/fec.py --case tests/cases/workload`` with the first
version of the commit rules, then with the stand-back rule (commit af89a3d).

With the first rules, none of the eight workload frames (40 errors each) came
out clean: each kept 1 to 4 wrong bits, and over 60 random frames only about
18% decoded fully. Every remaining error sat on a bit whose two ends flipped it
within the exchange latency of each other. Both messages apply, so the bit is
left as it was and both ends are dirty again. With lightly loaded tiles every
pass takes the same number of cycles, so the same two ends crossed again in
every pass, and the four passes ended after about 70 of the 250 window cycles.

The fix gives a crossing a fixed winner. A flip message that reaches the
higher-numbered end of a bit whose round it has flipped itself makes that end
stale, so only the lower end decodes again, and its flip clears the higher
end's stale bit. The model and then the RTL took the rule.

======================== ================= =================
figure                   before            after
======================== ================= =================
workload frames clean    0 of 8            8 of 8
wrong bits left          1 to 4 per frame  0
crossings (frame 0)      repeated          12, all resolved
======================== ================= =================
