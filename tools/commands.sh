#!/usr/bin/env bash
# The commands of the synthesis, layout, simulation and equivalence tools, one a line.
printf "%s\n" gatesyn laypnr poppy eqcheck
