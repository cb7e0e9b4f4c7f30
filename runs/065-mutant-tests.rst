065: directed tests for the surviving mutants
=============================================

The mutant check of run 046 left eight survivors, four of the 30 drawn over all modules and four of
the 20 in control logic. Four of them are registers that lost their reset. Each such register takes
a value from reset-held inputs at the first clock edge inside the reset, so a bench that keeps every
clock running in reset never sees them. The other four need stimulus that no run gave: a K28.4 in
slot 4 of lane 0, an SR on lane 2 alone in slot 3 just before an SE, and a frame start followed within
a few link cycles by a failed blanking whose BE would start a frame.

We gave the bench three new means and the cases the stimulus, with no change to the RTL. A case can
now stop a domain's clock while its reset is held, which the specification allows, so only the reset
itself can clear the domain (107, in the resets run). It can drive code errors on every lane from a
link reset's assertion up to the edge on which the domain leaves reset (99, symbols run). A blanking
check holds the lane words to HS alone for a span of pixel cycles, after the switch to LVDS and after
the pixel reset of the lvds run (22). The LVDS map runs on a gated clock that stops while the mode
copy is at its V-by-One reset value, so an LVDS word from before a reset shows for one cycle when the
copy returns. The symbols run gains a line with K28.4 as fill in every slot (26), an MSA whose last
byte on lane 2 is an SR with the SE in slot 4 (110), and a frame that starts with a line of four
pixels followed by a four-symbol blanking and a blanking without its BS on lane 3 (95). The model needed
line periods of any length and blankings as short as the specification allows, and its start-rows
estimate now takes the first write at or past the target row, since the short first line skips it.

The check ran with ``signoff run signoff/dpb.toml --only lock,design,bench,coverage,mutants`` on commit
b6f8fe9, with the same draw as run 046::

    PASS  bench        17 of 17 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 747 s
    mutants all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    mutants control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    coverage         lines 99.483 %, branches 98.622 %

=======  ==================================================  ==============  ==============
number   change                                              run 046         run 065
=======  ==================================================  ==============  ==============
8        queue column 9 row pick, pointer bit 0 inverted     survived        survived
22       LVDS lane 1 word without reset                      survived        lvds
26       BS on lane 0 slot 4 compared as K28.4               survived        symbols
29       lane 3 symbol error flag without reset              survived        survived
95       frame base stored without a line start              survived        symbols
99       lane 0 input valid flag without reset               survived        symbols
107      training state without reset                        survived        resets
110      SR on lane 2 slot 3 not recognized                  survived        symbols
all      caught of 30                                        26              28
control  caught of 20                                        16              20
=======  ==================================================  ==============  ==============

The twelve runs pass on the RTL and take 4.9 s together (4.4 s before, in the same check on commit
85b3945, which gave the survivors of run 046 again). Coverage did not move. Mutant 8 is the same logic
as the design, since pointer values 2k and 2k+1 fall on the same side of 9.5 for every k. Mutant 29
cannot reach a port. Its input is reset, the domain stays in reset for two link clock edges after
``link_rst_n`` rises, and its only reader is held in the same reset. The testbench notes give both
reasons.

The kill of 95 rests on timing. In a scratch copy of the bench that printed the packer's and the pixel
side's registers, the packer saw the lone frame start 18.5 ns after the frame toggle flipped, and the
pixel side took the frame base 41.8 ns after the flip. An RTL change that moves either by about 20 ns
hides the mutant again without failing the case. The lvds run also fails mutant 22 right after
configuration, but only because mutant runs start from all ones. The check after the pixel reset does
not depend on the start. Gate simulation was not run, and no make rule shows the new checks failing on
a bad revision other than the mutant runs of this check.