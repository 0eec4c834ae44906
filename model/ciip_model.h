/* CIIP reference model */

#ifndef CIIP_MODEL_H
#define CIIP_MODEL_H

#define CIIP_SAMPLE_MAX 1023
#define CIIP_MAX_SIDE 64
#define CIIP_MAX_CHROMA_SIDE 32
#define CIIP_MAX_MODES 8
#define CIIP_MAX_BLOCKS 16
#define CIIP_BLOCK_SAMPLES 16
#define CIIP_LINE_CAPACITY (2 * CIIP_MAX_SIDE + 5)
#define CIIP_CHROMA_LINE_CAPACITY (CIIP_MAX_CHROMA_SIDE + 2)
#define CIIP_COST_INITIAL 0xFFFFF
#define CIIP_MODE_PLANAR 0
#define CIIP_MODE_DC 1
#define CIIP_MODE_LAST 66

/* Tables of the specification */
extern const int ciip_angle_table[CIIP_MODE_LAST + 1];
extern const int ciip_inverse_angle_table[33];
extern const int ciip_filter_table[32][4];

/*
 * One predicted block: its reference pair and sizes. The angular process
 * uses width and height, planar runs on planar_width by planar_height, and
 * DC sums dc_width and dc_height samples, so the template region can give
 * each process its own size.
 */
typedef struct {
    const int *above;
    int above_last;
    const int *left;
    int left_last;
    int width;
    int height;
    int planar_width;
    int planar_height;
    int dc_width;
    int dc_height;
} ciip_block;

/* One CU as the engine receives it */
typedef struct {
    int width;
    int height;
    int mode_count;
    int modes[CIIP_MAX_MODES];
    int fuse_enable;
    int weight_force;
    int above[CIIP_LINE_CAPACITY];
    int left[CIIP_LINE_CAPACITY];
    int template_above[CIIP_LINE_CAPACITY];
    int template_left[CIIP_LINE_CAPACITY];
    int chroma_above[2][CIIP_CHROMA_LINE_CAPACITY];
    int chroma_left[2][CIIP_CHROMA_LINE_CAPACITY];
    int recon_template[CIIP_MAX_BLOCKS][CIIP_BLOCK_SAMPLES];
    int inter_template[CIIP_MAX_BLOCKS][CIIP_BLOCK_SAMPLES];
    int inter_luma[CIIP_MAX_SIDE * CIIP_MAX_SIDE];
    int inter_chroma[2][CIIP_MAX_CHROMA_SIDE * CIIP_MAX_CHROMA_SIDE];
} ciip_cu;

/* Mode decision of one CU */
typedef struct {
    int mode_count;
    int mode[CIIP_MAX_MODES];
    int cost[CIIP_MAX_MODES];
    int m1;
    int c1;
    int m2;
    int c2;
    int valid2;
    int fused;
    int w1;
    int w2;
    int cost_intra;
    int cost_inter;
    int weight;
} ciip_decision;

/* Intra prediction and blended output of one CU, raster order */
typedef struct {
    ciip_decision decision;
    int intra_luma[CIIP_MAX_SIDE * CIIP_MAX_SIDE];
    int intra_chroma[2][CIIP_MAX_CHROMA_SIDE * CIIP_MAX_CHROMA_SIDE];
    int luma[CIIP_MAX_SIDE * CIIP_MAX_SIDE];
    int chroma[2][CIIP_MAX_CHROMA_SIDE * CIIP_MAX_CHROMA_SIDE];
} ciip_result;

/* Sample process */
int ciip_mode_from_code(int code);
int ciip_line_sample(const int *line, int last, int index);
int ciip_reference(const ciip_block *block, int mode, int index);
int ciip_angular_sample(const ciip_block *block, int mode, int x, int y);
int ciip_planar_sample(const ciip_block *block, int x, int y);
int ciip_dc_value(const ciip_block *block);
int ciip_predict_sample(const ciip_block *block, int mode, int x, int y);

/* Block geometry of a CU */
void ciip_luma_block(const ciip_cu *cu, ciip_block *block);
void ciip_template_block(const ciip_cu *cu, ciip_block *block);
void ciip_chroma_block(const ciip_cu *cu, int component, ciip_block *block);
int ciip_template_block_count(int width, int height);
void ciip_template_position(int width, int block, int index, int *u, int *v);

/* Template cost */
void ciip_predict_template(const ciip_cu *cu, int mode, int blocks[][CIIP_BLOCK_SAMPLES]);
int ciip_satd(const int *predicted, const int *reconstructed);
int ciip_template_cost(const int predicted[][CIIP_BLOCK_SAMPLES],
                       const int reconstructed[][CIIP_BLOCK_SAMPLES], int count);

/* Mode decision */
void ciip_best_two(ciip_decision *decision);
void ciip_fuse(ciip_decision *decision, int fuse_enable);
int ciip_blend_weight(int cost_intra, int cost_inter, int weight_force);
void ciip_decide(const ciip_cu *cu, ciip_decision *decision);

/* Whole CU */
void ciip_run(const ciip_cu *cu, ciip_result *result);

#endif
