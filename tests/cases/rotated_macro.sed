0,/\( fakeregfile_128x64 + [A-Z]* ( [0-9]* [0-9]* )\) N /s//\1 W /
