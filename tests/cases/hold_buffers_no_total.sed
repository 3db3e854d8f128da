# Hold-buffer report cut before its total line
/^total /d
