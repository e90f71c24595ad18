# no edits in this round
