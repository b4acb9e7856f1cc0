# Release 1.0's final DEF (run chip_09, commit 0d810b3): the ECO starts from this layout
4abffb6435adea24efa1af2a23024deaa6037079ab1b1c324b7206956553ea40
