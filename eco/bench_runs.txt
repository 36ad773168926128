# Extra runs of the release 1.2 bench, one plusargs entry a line
+test=factored
