#!/bin/sh
# Four-state simulation for the project's own checks, with the arguments of
# the simulator's sim command
exec poppy sim "$@"
