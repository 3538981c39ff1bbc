# trunk stages kept apart
# Both halves' near stages register the same samples, and so do their far
# stages, so synthesis merged each pair of stages into one register that drove
# two pairs of engines across half the die (78 slew pins at SS in
# leshan_eq-signoff-1). Keep holds one stage at each pair, as planned.
select -assert-min 30 *eq_dist*/w:half*.near_* *eq_dist*/w:half*.far_* %u %ci1 *eq_dist*/c:* %i
setattr -set keep 1 *eq_dist*/w:half*.near_* *eq_dist*/w:half*.far_* %u %ci1 *eq_dist*/c:* %i
select -clear
