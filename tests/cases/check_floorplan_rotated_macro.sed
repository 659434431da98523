# Turns the first register file of the lane from MY (FN) to R0 (N), so its pins face west
0,/fakeregfile_64x64 + \(PLACED\|FIXED\|FIRM\) ( \([0-9]*\) \([0-9]*\) ) FN/s//fakeregfile_64x64 + \1 ( \2 \3 ) N/
