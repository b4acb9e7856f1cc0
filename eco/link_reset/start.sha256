# Release 1.1's final DEF (run chip_13, commit 48a2747): the ECO starts from this layout
7cf469e9d8149e089d8eb5a15a51a03a27cf3a41877948f21206e1465bda6e7d
